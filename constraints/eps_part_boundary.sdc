# Partition drive and load

# Model the top's drivers and loads
# Leave this file out when the partition's timing views are written, because
# a view would otherwise count the clock port's driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
