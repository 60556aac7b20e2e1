# Scan shift mode for the timing views, without outside drivers
set ::sdc_without_drivers 1
source [file join [file dirname [info script]] shift.sdc]
