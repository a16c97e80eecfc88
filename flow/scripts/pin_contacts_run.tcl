# swp_port: contacts of stored wires on pins away from the pins' access points, on the routed
# database SWP_DB (make pin-contacts); SWP_PIN_CASE names a script in tests/cases/pin_contacts
# that edits the database first. Fails when any contact is found, or when the check cannot run.
# A resumed detailed route (make route-repair, make eco) clears the nets of such pins itself.
read_db $::env(SWP_DB)
if {[info exists ::env(SWP_PIN_CASE)] && $::env(SWP_PIN_CASE) ne ""} {
  source $::env(SWP_PIN_CASE)
}
source [file dirname [info script]]/pin_contacts.tcl
set block [ord::get_db_block]
set found [swp::pin_contacts $block]
set pins [swp::report_pin_contacts $found $::env(SWP_PIN_REPORT)]
foreach pin [lrange $pins 0 19] {
  puts "pin contact away from access points: $pin"
}
if {[llength $pins] > 0} {
  puts "FAIL pin contacts: [llength $pins] pins touched away from their access points ([llength $found] contacts), listed in $::env(SWP_PIN_REPORT)"
  exit 1
}
puts "PASS pin contacts: every wire contact on a pin lies on one of its access points"
