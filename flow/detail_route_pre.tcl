# Before detailed routing: thread count, then decap in the free sites

# Detailed routing is most of the run: 101 minutes on 8 threads in run 6, 69 on 12.
# Its result depends on the thread count, so the count is fixed here.
set_thread_count $::env(DETAILED_ROUTE_THREADS)

source $::env(PROJECT_DIR)/flow/decap.tcl
