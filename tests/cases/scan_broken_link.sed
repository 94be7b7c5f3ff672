# Deliberate test bug: the first flop of chain 3 leaves shift mode, so the chain is cut there
/^ *\.SE(.*),$/{
  N
  s/\.SE([^)]*),\(\n *\.SI(scan_in\[3\]))\)/.SE(1'b0),\1/
}
