read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
write_def $::env(DEF_FILE)
