# va_slice abstract and timing views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/views.tcl
