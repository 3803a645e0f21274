read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
