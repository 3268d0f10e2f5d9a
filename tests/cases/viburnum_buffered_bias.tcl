# A buffer between the first bias pad and the double column of column 3.
set block [ord::get_db_block]
set net [[[$block findInst u_pad_top_bias_0] findITerm padres] getNet]
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] bias_case_buffer]
set branch [odb::dbNet_create $block bias_case_branch]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $branch
set column [$block findInst {u_core.g_dc\[3\].u_double_column}]
foreach iterm [$column getITerms] {
    if {[$iterm getNet] eq $net} { $iterm disconnect; $iterm connect $branch }
}
