# chipinge_va final checks and views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/final.tcl
