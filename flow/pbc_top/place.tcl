# Placement follow-up

# Connect the supplies of the cells that repair added
global_connect
