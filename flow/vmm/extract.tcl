# the ECO's extraction, in a process of its own: extract_parasitics drops the detailed router's patches from the
# database that it reads, and the ECO goes on editing and routing its database, and writes it last
source flow/common/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
