# the top has no SRAM of its own, and the tree builder balances the partitions' clock pins against the top's
# flops by the clock tree paths in their timing views
set early_masters {}
