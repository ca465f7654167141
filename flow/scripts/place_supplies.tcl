# Buffers from timing-driven placement and repair_design come without supply
# connections.
global_connect
