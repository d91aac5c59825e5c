source flow/setup.tcl
set mirror_in $build_dir/$::env(MIRROR_IN).odb
set mirror_out $build_dir/$::env(MIRROR_OUT).odb
file mkdir $report_dir

# MIRRORING
# optimize_mirroring runs in a session of its own, on the stage's database
# as written. At the end of the tree stage it mirrored 18,756 or 18,755
# cells of one and the same placement, depending on what the session had
# done before and the environment it started with; from a fresh session it
# gave the same result under every environment tried.
set_thread_count $thread_count
read_db $mirror_in
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/$::env(MIRROR_OUT)_check.txt

write_db $mirror_out
