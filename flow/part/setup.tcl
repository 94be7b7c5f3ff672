# Partition session setup

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
