# PLACE AND ROUTE
# The router runs every step of the layout flow; it takes OpenROAD's commands and the flow's variables
LAYOUT_EXE ?= /usr/local/bin/laypnr
