# Moorea-ROB

Moorea-ROB is the distributed reorder buffer of a four-cluster core.

Test command (what CI runs):

    make ci
