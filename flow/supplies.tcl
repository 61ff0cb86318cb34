# Supply connections

# Connect the cells that buffering and repair added to the grid
global_connect
