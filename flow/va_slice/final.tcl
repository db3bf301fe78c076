# va_slice final checks and views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/final.tcl
