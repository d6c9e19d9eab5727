# Wire parasitics of the layout sessions

# With the platform's wire values alone, the placement and global-route estimates put the top's
# clock trunk 14 to 26 ps (FF) slower than the routed and extracted tree, so the tree builder and
# every hold repair saw the partitions' registers about 10 ps further ahead of the top's than
# they end up. With the extraction rules loaded, the estimates of the same trunk come within 1 ps
# of extraction. The rules stay in force when the flow's own scripts set wire values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
