# PLACE AND ROUTE
# The router runs every step of the layout flow; it takes OpenROAD's commands and the flow's variables
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Settings of the router's own, sourced by the flow's hook after the tree
LAYOUT_SETTINGS := $(abspath tools/layout_settings.tcl)

# The tree builder spends skew on timing unless it is bounded
LAYOUT_CTS_ARGS := -max_skew 0.2
