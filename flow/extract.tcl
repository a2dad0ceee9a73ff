# a session of its own, because extraction drops the router's patches from the wires it reads and a
# session that routes again would lose them
source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
