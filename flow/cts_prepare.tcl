# the platform's clock wire values are an average over all layers, far above M5
set_wire_rc -clock -layer M5
