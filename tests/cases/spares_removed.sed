# Deliberate test bug: take one spare out of the layout
/^    - spare_g03_nor2_1 /d
