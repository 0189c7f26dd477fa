# Mesquite power grid settings

# Power grid
# M5 stripes stand twice as dense as the M6 mesh, because the single-cut stacks from the M2 rails up to M5 carried most of the static drop.
set stripe_pitch 2.7
set mesh_pitch 5.4
set mesh_offset 0.513
set riser_width 0.544
set riser_pitch 10.8
set riser_offset 1.0
set strap_width 1.6
set strap_pitch 5.4

# Bumps
set bump_pitch 50.0
set bump_size 16.0
