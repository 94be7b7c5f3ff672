# Deliberate test bug: leave a wired spare off the list of used ones
/^spare_g15_nor2_1$/d
