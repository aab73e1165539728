source constraints/func.sdc

# Every path from the tag macros is cut, which leaves the tag to data class empty.
set_false_path -from [get_cells -hierarchical -filter "ref_name == fakeram7_64x28"]
