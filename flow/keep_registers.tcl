# The floorplan step sweeps logic whose outputs nothing reads. Synthesis keeps every register of the
# source on purpose, so the registers are held until the scan swap, which needs them free again.
set_dont_touch [all_registers]
