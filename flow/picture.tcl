# Courser-CSD layout pictures

# Read the DEF with every view it names
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef \
    $platform_lef/sg13g2_io.lef $platform_lef/bondpad_70x70.lef \
    $sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set hide_grid [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Draw the signal wires of a routed layout over the cells, or the cell density and estimated
# congestion of a placed one
# Coarse bins keep the heat maps small.
if {$::env(PICTURE_VIEW) eq "routed"} {
  save_image -width 600 {*}$hide_grid $::env(PICTURE_PNG)
} else {
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap RUDY GridX 20
  gui::set_heatmap RUDY GridY 20
  save_image -width 640 {*}$hide_grid \
    -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE_PNG)
  save_image -width 640 {*}$hide_grid \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    [file rootname $::env(PICTURE_PNG)]_congestion.png
}
puts "picture: wrote $::env(PICTURE_PNG)"
