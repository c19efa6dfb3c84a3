# Detailed routing threads, for the route and ECO stages
# At 12 threads the router of R15 (173,000 cells) grew to 47.6 GB of the machine's 47 GB and was
# stopped by the kernel in its second iteration; its memory grows with the number of workers.
set route_threads 8
