# Deliberate test bug: a count at 65,535 wraps to 0 on its next failure
s/^\(      if (fail\[channel\]\) && !(&count))\( begin\)$/\1)\2/
