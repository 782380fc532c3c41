# Repair adds buffers after the grid was connected, so their supply pins are joined here
global_connect
