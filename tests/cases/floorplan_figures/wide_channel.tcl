# a channel between partitions A and B wider than the 25 um that the floorplan leaves
dict set channel_plan u_part_a south 40.0
