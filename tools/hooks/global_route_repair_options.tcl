# laypnr's setup repair before detailed routing sizes all cells together,
# on paths that met too, and at the 1.25 GHz top it then buffered 1,156 nets
# for five ends still under the margin (run release_6: 20,005 cells after
# the tree, 21,119 after this stage). -few_cells keeps to the cells of the
# failing paths; on the same database it reached +7.8 ps with 144 cells
# resized and none added for setup, and the repair's own hold step added
# 39 hold buffers. With pin swaps as well, one gcell edge at the band's
# tightest area (114% of what detailed routing can fill before any repair)
# stayed one track over its adjusted capacity, also after a full reroute,
# so pins are not swapped. The 1.0625 GHz top met the same fault with the
# partitions of the two-port state banks: it began this stage at -14.8 ps,
# and the stock repair buffered 3,161 nets (20,271 cells after the tree,
# 23,469 after this stage), so both grades take the narrow repair.
lappend global_route_repair_options -few_cells -skip_pin_swap
