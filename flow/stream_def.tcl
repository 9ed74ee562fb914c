# DEF of a stage for the layout stream

source flow/load.tcl
open_stage $::env(STREAM_STAGE)
write_def $::env(STREAM_DEF)
