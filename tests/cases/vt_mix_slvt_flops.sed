# Deliberate test bug: the partition's stage 3 edge registers become SLVT flops
/^    - edge_data_s3\\\[[0-9]*\\\]\S* SDF/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /
