# Mesquite platform settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Map with LVT ahead of RVT, because the first flavor gives the flops and clock buffers.
set vt_flavors {L R}
set window_macro fakeram7_256x32
set log_macro fakeram_256x64
