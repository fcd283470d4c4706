# =====================================================================
# pnr_hooks.tcl       Router options beyond OpenROAD's own
# =====================================================================

# The flow's repair calls append these lists, which stay empty where the
# flow runs in OpenROAD itself.

# Hold repair pads only the endpoints that miss the margin. Without the
# option laypnr also pads endpoints that meet it narrowly (RSZ-9495), up
# to a share of the area, so the tile level's count moved by thousands
# of cells with small changes ahead of the repair.
set ::hold_repair_options {-hold_missed_only}

# Repairs on a routed database move no cell and place nothing again
set ::eco_move_options {-skip_cell_moves -skip_placing_again}
