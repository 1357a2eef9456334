set block [ord::get_db_block]
set spare [$block findInst spare_0_flop_0]
if {$spare eq "NULL"} { error "no spare flop spare_0_flop_0" }
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set chain_net [[$inst findITerm SI] getNet]
    if {$chain_net ne "NULL"} break
}
[[$spare findITerm SI] getNet] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_net
[$inst findITerm SI] disconnect
set link [odb::dbNet_create $block spare_link]
[$spare findITerm QN] connect $link
[$inst findITerm SI] connect $link
