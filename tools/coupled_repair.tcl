# Repair with coupling counted

# Time the repairs with the router's model of switching neighbours alone
# The aim's fitted terms and the tree that virtual clocks follow are set apart, as in
# tools/coupled_timing.tcl, so the repairs close the figure that make coupled-timing judges.
# tools/coupled_routed_repair.tcl ends the aim after the repair on the detailed routes.
set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms 1
set_signoff_aim -coupling 2
