# Top-level libraries at two corners

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)

# Read the slow and fast corners, macros last in each
# The log SRAMs have one typical view, which both corners read.
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
