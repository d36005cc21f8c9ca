# OUTLINE
# The core at 63% of the first synthesis's cells with scan flops and the SRAMs (run d640-synth-1), kept
# fixed from then on
D640_CORE := 4318.56 1062.18
