# Move the westmost VDD M7 strap over u_part1 0.5 um east, off its vias
s/^\(      NEW M7 544 + SHAPE STRIPE\) ( 146250 144657 ) ( 146250 226467 )$/\1 ( 146750 144657 ) ( 146750 226467 )/
