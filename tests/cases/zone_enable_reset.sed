/^      zone_address = {4{firmware_address}};$/{
n
a\
    if (reset) begin\
      zone_enable = '0;\
    end
}
