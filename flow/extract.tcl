# Extracts the parasitics of a routed database into a SPEF file, in a session of its own: extraction
# drops the router's patches from the wires it reads, so a session that routes again must not extract.
# EXTRACT_DB (database), EXTRACT_SPEF (output).
source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
