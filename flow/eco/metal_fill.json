{
  "base": "flow/riomar_eps/metal_fill.json",
  "net_keep_out": {
    "nets": "flow/eco/fill_keep_out.txt",
    "distance": 2.0
  }
}
