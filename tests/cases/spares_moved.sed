# Deliberate test bug: move one spare flop to the die's corner, away from its group
/^    - spare_g05_dff_1 /s/( [0-9]* [0-9]* )/( 0 0 )/
