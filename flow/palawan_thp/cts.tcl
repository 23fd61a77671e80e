# The partitions' flops lie about 300 ps behind their clock pins at SS (clock tree paths of their timing views).
# On the tree builder's macro tree they share a branch with the top's clock gates, which then open hundreds of
# picoseconds ahead of the flops that drive their enables. The partitions' clock pins are therefore hung on the
# register tree as early sinks, as the SRAMs are inside a partition.
set early_masters {thp_partition}
set early_lead_ps 300.0
