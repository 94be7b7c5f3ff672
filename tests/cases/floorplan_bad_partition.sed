# Deliberate test bug: turn a mask bank away from the checkers
/^    - u_mask_fetch\.u_bank_even\.u_macro fakeram7_128x64 /s/ FN ;$/ N ;/
