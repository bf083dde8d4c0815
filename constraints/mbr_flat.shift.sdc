# shift mode of the top with the four partitions read flat; times in ps

# The top's constraints hold for the whole hierarchy. The partitions' own shift constraints add
# only port budgets, which are inner nets here, and bounds on their reset inputs, which the top
# already holds inactive at its ports.
source constraints/mbr_flat.top.sdc
read_top_constraints constraints/mbr_top.shift.sdc
