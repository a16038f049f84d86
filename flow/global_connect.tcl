# Supply connections of late cells

# Join the supply pins of the cells added since the power grid (port, scan and repair buffers)
global_connect
