# Buffers added by placement repair come without supply connections until a later stage, and the
# placed database is judged in CI, so they are connected here. Instances held with dont_touch (the top's
# clock definition gates) refuse new connections, so they are released for the connection and held
# again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
