# cells that repair added join the supplies
global_connect
