# Deliberate test bug: reset no longer holds the partitions' root gates open
s/^\(  assign gate_enable = ctl_gate_en\) | rst;$/\1;/
