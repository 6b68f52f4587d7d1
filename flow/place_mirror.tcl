# Cell mirroring, in a session of its own that does nothing else
#
# optimize_mirroring keeps the nets in a hash table keyed by their addresses,
# sorts them by half-perimeter with an unstable sort and collects candidate
# cells through a set ordered by address, so which of two equal moves it makes
# follows where the allocator put each object. In the session that built the
# placement, the repair buffers and their nets were made after multi-threaded
# work, and the result varied from run to run (runs 8, 9, 12 and 13). Here
# every object comes from read_db on one thread before any other work: reading
# the Liberty views first also changed the result. The make recipe runs this
# session at one thread, and flow/place_check.tcl does the rest.
read_db $::env(OUT_DIR)/6_place_legal.odb
set_thread_count 1
optimize_mirroring
write_db $::env(OUT_DIR)/6_place_mirror.odb
