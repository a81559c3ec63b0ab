# Top flow setup

source flow/setup.tcl

# Read the partitions' timing views at the slow corner
# The partitions are read from PARTITION_ROOT where it is set, so that the
# top can be built on a fixed copy of partitions that are still changing.
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : [file dirname $build]}]
foreach partition $partitions {
  set partition_dir($partition) $partition_root/$partition
  read_liberty $partition_dir($partition)/${partition}_slow.lib
}
