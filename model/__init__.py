"""Reference model of Moorea-ROB and the generator of the directed cases."""
