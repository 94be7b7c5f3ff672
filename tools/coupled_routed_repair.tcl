# Repair on the detailed routes with coupling counted

# Repair setup and hold on the router's extraction
# The repair on the global routes leaves some hold misses that only setup slack could mend,
# and the routes move some paths. The margin is small because the timing already counts what
# switching neighbours take from hold.
repair_routed_timing -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" -hold_margin 2

# End the aim before the database is written
# The database keeps it, and the views and later sessions must time as sign-off does.
set_signoff_aim -off
