# TOP LAYOUT
# laypnr's tree builder spends skew on data paths unless told otherwise. The
# top's branches are delayed by hand to the partitions' registers, so its
# trees are built without looking at the data paths (-no_timing), with at
# most 40 ps of skew inside a tree. Note that -max_skew 0 means no limit.
ORFS_SOLSTICE_VOQ += CTS_ARGS="-no_timing -max_skew 40"
