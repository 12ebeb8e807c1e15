# the top's input buffers stand at their pins, as the tile's do
set input_buffers_at_pins 1
