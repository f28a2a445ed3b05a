# Supply connection after placement

# Tie the supply pins of the buffers that placement and repair added
global_connect
