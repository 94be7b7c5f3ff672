# Cut the partition's edge input budget to 100 ps
s/-max [0-9]* \$edge_inputs/-max 100 $edge_inputs/
