# Partition session setup at two corners

set_thread_count $::env(THREADS)

# Read the slow and fast corners, macros last in each
# The SRAMs have one typical view, which both corners read.
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
