# Flat timing's feed-through figure 3 ps later
s/^FLAT func inputs feed_through 8\.2 ps at/FLAT func inputs feed_through 11.2 ps at/
