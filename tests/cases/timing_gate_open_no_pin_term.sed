# Deliberate test bug: the root gate demand loses the pin term, so it follows the record term alone
s/^\(    assign demand\[p\] = access_request\[p\] || \)record_demand\[p\];$/\1(partition_enabled[p] \&\& active_next);/
