# The router's settings for the top's repair on global routes
#
# laypnr's repair_design also buffers nets into and over the hardened partitions, and nets
# that switching neighbours may throw, as cures against crosstalk (RSZ-9972, RSZ-9976). No
# limit of the specification or of sign-off asks for them: sign-off times the extracted
# wires without coupling, and judges slew, load and fanout by Liberty and the constraints,
# which the repair still meets. On release 1.2's first routed top (run release-04) these
# cures were the 6,206 buffers that the step inserted in 5,890 nets: with them off it inserted
# none, and the top's cells drew about 0.8 mW less at full load (run top-09-full-load).
set_signoff_parts -noise_cures 0
