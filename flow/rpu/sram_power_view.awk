# Copies an SRAM Liberty view without its internal_power groups, under the library name given in
# -v name=..., so that the macro's power is only the leakage and the figure given to sign-off.
/^library *\(/ && name != "" {
  print "library(" name ") {"
  next
}
skip == 0 && /internal_power *\( *\) *\{/ {
  skip = 1
  depth = 0
}
skip == 1 {
  depth += gsub(/\{/, "{")
  depth -= gsub(/\}/, "}")
  if (depth <= 0) {
    skip = 0
  }
  next
}
{ print }
