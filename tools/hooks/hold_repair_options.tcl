# laypnr also pads ends that meet the hold margin narrowly, unless told to
# keep nothing in hand there. The margins of the flow are measured ones.
lappend hold_repair_options -hold_missed_only
