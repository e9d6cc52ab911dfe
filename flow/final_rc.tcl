# M8 and M9 resistance, from the kit's extraction rules, for the supply straps there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
