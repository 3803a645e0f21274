define_corners {*}[dict keys $cell_corners]
dict for {corner suffix} $cell_corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach macro $sram_cells {
        read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}
