# West edge pin order of the network solver. Each list runs from
# north to south on Metal3, and name[first..last] stands for every bit of a
# bus in that order. The ingress fills the north half of the edge and the
# egress the south half.

set ingress_pins {
    s_axis_tvalid
    s_axis_tready
    s_axis_tlast
    s_axis_tdata[0..63]
}

set egress_pins {
    m_axis_tvalid
    m_axis_tready
    m_axis_tlast
    m_axis_tdata[0..63]
}
