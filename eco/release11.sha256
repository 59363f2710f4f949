eb355d310f102e53fed40c0d73ca1bcc7fb87226336af07a6ddd9b17ac850c43  rslv_top/6_final.def
80f60965acf836bd5092d9559a75815e5b794b420895156fea13d12b12b4d633  rslv_top/6_final.gds
bc404736fc8dc7f82271ac59c351df17009e2a48f4113589d54a430dc338deaf  rslv_top/6_final.v
449a932eed775b7d62cda698d02126dd2a6acd633f1a091ae01e4139df063511  rslv_bank/handoff/rslv_bank.gds
49c3163d4f8b1a8391bb3c41d8eda1e36f3fc9f4723d21ab3255a3c1c7eb5ad9  rslv_bank/handoff/rslv_bank.lef
df164d7a305e9b61683d93aa1e84aff818a7a9900ef37bdf6f048a38fea96f9c  rslv_bank/handoff/rslv_bank_slow.lib
8d7bbe2d4d4974999ad23d80c5c96a9334a44cb430035e45bab0dda4fe170b54  rslv_bank/handoff/rslv_bank_typical.lib
3d6c4a52651e71ab437dffcb8636a3698dfc8ee0d812b6d36f14cf943f06fbf1  rslv_bank/handoff/rslv_bank_fast.lib
8fb5db4a28be6a4f2122182410ee436d5fba718458927ff64e562c48cdf8cd59  rslv_bank/handoff/rslv_bank.v
3d8b7d7f863d8a57dd4b23e2742d0ab6f62f9b3cc14ab65d741b4659c1a19865  rslv_bank/handoff/rslv_bank.spef
