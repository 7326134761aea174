# the partition before its layout has written views: its RTL's ports, no arcs
[[macro]]
name = "dmt_port"
