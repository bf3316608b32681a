# Ahead of the detailed route: its own pinned thread count (ROUTE_CORES in flow/backend.mk)

set_thread_count $::env(ROUTE_CORES)
utl::info FLW 959 "detailed route on $::env(ROUTE_CORES) threads"
