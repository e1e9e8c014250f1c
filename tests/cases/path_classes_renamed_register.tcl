# The reissue offer's valid register takes another name, as a new synthesis might give it, while its class keeps
# the paths into reissue_tag
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_tag_table.reissue_valid*} [$inst getName]]} {
        $inst rename [string map {reissue_valid reissue_offer_valid} [$inst getName]]
    }
}
