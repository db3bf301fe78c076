# va_slice detailed route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/detail_route.tcl
