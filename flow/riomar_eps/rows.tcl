# Rows around the partitions

# Keep a halo clear of cells around each partition, so that its pins stay reachable
lassign $::env(PARTITION_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
