# Level, folders and the layout views of the technology, cells and macros

set level $::env(LEVEL)
set build build/$level
set platform $::env(PLATFORM_DIR)
file mkdir $build
set_thread_count $::env(THREADS)

source flow/$level/setup.tcl

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $macro_lefs {
  read_lef $lef
}
