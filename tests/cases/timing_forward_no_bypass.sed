# Deliberate test bug: the word being written no longer bypasses the bank's read data
s/^\(      forward_update\[bank\] = \)update_write\[bank\] && (update_address\[bank\] == lookup_address\[bank\]);$/\11'b0;/
