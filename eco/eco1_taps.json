{
  "address_zero": {
    "inputs": {
      "a0": "q:u_ring.address[0]", "a1": "q:u_ring.address[1]", "a2": "q:u_ring.address[2]",
      "a3": "q:u_ring.address[3]", "a4": "q:u_ring.address[4]", "a5": "q:u_ring.address[5]",
      "a6": "q:u_ring.address[6]", "a7": "q:u_ring.address[7]"
    },
    "value": "~(a0 | a1 | a2 | a3 | a4 | a5 | a6 | a7)"
  },
  "register_read_n": {
    "inputs": {
      "valid": "port:ring_in_valid", "p0": "q:u_ring.position[0]", "p1": "q:u_ring.position[1]",
      "serving": "q:u_ring.serving", "write": "q:u_ring.write_packet"
    },
    "value": "~(valid & p1 & ~p0 & serving & ~write)"
  }
}
