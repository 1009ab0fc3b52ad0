read_db $::env(VIEWS_DB)

# parasitics
# The rules hold one process corner. The corners differ only in the capacitance scale that
# the make file sets in each corner's copy of this file.
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_OUT)
