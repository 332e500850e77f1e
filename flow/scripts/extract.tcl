read_db $::env(EXTRACT_INPUT)

# EXTRACTION
# The extraction reorders the wires that it reads, and the detailed router then rejects some of them as
# non-orthogonal (DRT-1010), so it runs in a session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
