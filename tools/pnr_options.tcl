# the router's own options for the flow's steps, which OpenROAD lacks
# The tree builder spends skew on timing unless -max_skew bounds it. A leaf slew aim of 60 ps kept the
# SRAM and register sinks within 51 ps of each other, where the libraries' aim left 78.
set ::tool_options(clock_tree_synthesis) {-max_skew 20 -max_slew 60}
