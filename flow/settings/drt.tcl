# the router alone runs on 8 threads, because at this size 4 would take hours
set route_thread_count 8
set route_end_iteration 64
