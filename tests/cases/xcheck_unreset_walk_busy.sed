# Bad input of the four-state reset check: walk_busy loses its reset and holds itself
s/      walk_busy <= 1'b0;/      walk_busy <= walk_busy;/
s/      walk_busy <= (occupancy/      walk_busy <= walk_busy || (occupancy/
