..
   =====================================================================
   README.rst           Change files of the slice ECO
   =====================================================================

##########################
Slice ECO changes
##########################

The ECO stage of the slice applies every ``*.tcl`` file of this folder,
in name order, to the routed database before it repairs what timing
still needs. A list given to make as ``ECO_CHANGES_slice`` replaces the
folder's files, and the stage is redone whenever the content of a
listed file changes.

A change file holds plain OpenROAD commands on cells and nets found by
name, of these kinds:

- sizing, with ``replace_cell`` to a cell of the same function;
- buffers, with ``insert_buffer`` and both ``-buffer_name`` and
  ``-net_name``;
- connections of spare cells, with ``disconnect_pin`` and
  ``connect_pin``;
- metal-only rewiring between cells that are already placed.

New and resized cells are legalized while every other cell stays
locked, and every net whose pins changed or moved is routed again.
