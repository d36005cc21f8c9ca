# HAND-OFF VIEWS
# The router reads its own database of the routed layout for the abstract, the netlists and the timing models
VIEWS_EXE ?= /usr/local/bin/laypnr
VIEWS_FLAGS := -no_init -no_splash -threads 4 -exit

# Each layer in use is closed over the die but for a band of 2 um along the edge, where its shapes stay as
# drawn, so that the pins and their neighbours show exactly
VIEWS_ABSTRACT_ARGS := -edge_detail 2
