# Drop the total capacitance of the first net
0,/^\*D_NET/s/^\(\*D_NET [^ ]*\) .*$/\1/
