# repair margins of the flow, beyond the sign-off constraints

# The memories capture about 60 ps after the flops that launch into them at FF, against a 50 ps hold time, and hold
# repair on estimated wires left three of their inputs 4 ps short once routed. Their clock pins get 15 ps more hold
# uncertainty here, so the flow repairs those paths with room.
set_clock_uncertainty -hold 25 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] \
  -filter "name == wclk || name == rclk"]
