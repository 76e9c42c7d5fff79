source flow/settings.tcl
source flow/extract.tcl

# The extractor rewrites the router's wires in the database it reads, so it runs in a
# session of its own, and the database is never written back.
read_checkpoint $::env(CHECKPOINT)
extract_corners $::env(CHECKPOINT)
