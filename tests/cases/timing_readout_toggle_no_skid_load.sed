# Deliberate test bug: the output register loads only from the FIFO, never from the skid register
s/^\(  assign output_load = output_open && \)(skid_valid || fifo_pop);$/\1fifo_pop;/
