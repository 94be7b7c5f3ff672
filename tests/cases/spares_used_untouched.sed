# Deliberate test bug: list a spare that the change leaves tied as used
$a\
spare_g00_nand2_1
