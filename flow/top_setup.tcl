# Top flow setup

source flow/setup.tcl

# Read the partitions' timing views at the slow corner
foreach partition $partitions {
  set partition_dir($partition) [file dirname $build]/$partition
  read_liberty $partition_dir($partition)/${partition}_slow.lib
}
