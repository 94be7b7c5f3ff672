# Deliberate test bug: cut one spare input from its tie cell
/^    - spare_g02_low /s/ ( spare_g02_nand2_1 B )//
