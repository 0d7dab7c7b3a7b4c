# Design repair at placement keeps the scan flops at their size. A resized
# scan flop changes the load on its clock net and on scan_en, nets of
# thousands of pins, and each update after it estimates that net again and
# recomputes the delays behind it, about 0.1 s for each of the last 27,000
# drivers of the repair's order. Setup repair after detailed placement may
# still resize them.
set_dont_use {SDFH*}
utl::info FLW 1000 "Design repair at placement keeps the SDFH scan flops at their size."
