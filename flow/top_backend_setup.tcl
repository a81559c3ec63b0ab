# Top back-end setup

source flow/backend_setup.tcl

# Read the partitions' timing views at both corners
# Each view was written in a session with its corner alone, so its
# clock-to-output and clock tree delays are that corner's own.
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : [file dirname $build]}]
foreach partition $partitions {
  set partition_dir($partition) $partition_root/$partition
  foreach corner {slow fast} {
    read_liberty -corner $corner $partition_dir($partition)/${partition}_$corner.lib
  }
}
