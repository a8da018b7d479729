# values of the extraction rules, so that the drop analysis can run over the mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
