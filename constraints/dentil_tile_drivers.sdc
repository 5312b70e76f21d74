# Dentil-CGRA tile: drivers of the inputs, left out of the tile's timing views
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
