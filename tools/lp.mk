# RELEASE 1.2
# The router's own bounds on the clock tree, and its settings after the tree
LP_CTS_ARGS := -max_skew 0.2 -no_inverters -max_slew 0.14
LP_SETTINGS := $(abspath tools/layout_settings.tcl)

# RELEASE 1.2 EQUIVALENCE
# The routed clock gates take their test enable from test_mode, so it is held off with scan_en. The hints
# are those that synthesis wrote for the patched RTL.
LP_EQ_SETTINGS = EQ_HINTS=$(ECO_SYNTH_DIR)/hints EQ_CONSTANTS='{scan_en: 0, test_mode: 0}'
