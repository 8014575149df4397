# Via resistance for extraction
#
# The kit's technology LEF gives its cut layers no resistance, so OpenRCX
# extracted every via at 0 ohm and the routed clock trees came out faster than
# they are. The values per cut are the platform's own (setRC.tcl), which
# stops at V8; V9 takes V8's.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
