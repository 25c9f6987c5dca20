# Supply connection after timing repair

# Join the buffers and resized cells that repair_timing added to the supply nets
global_connect
