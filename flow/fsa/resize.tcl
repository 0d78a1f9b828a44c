# Placement repair setup

# Release the macro row nets
# They were held only through the timing-driven placer's buffer removal, and
# repair must be free to resize and buffer them, hold repair at the macro
# inputs included.
set released 0
foreach net [get_nets -quiet macro_row_net_*] {
  unset_dont_touch $net
  incr released
}
puts "resize: released $released macro row nets"
