# ==============================================================================
# release_1.4_4lane.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "4fd068f882053c3c6e872eb118dcfd39e993f313"
configuration = "four-lane derivative"
target        = "final"
make_args     = "GRADE=4lane"
flow          = "4lane"
chains        = "build/4lane/results/asap7/ctb/base/scan_chains_cts.txt"
routed_def    = "build/4lane/results/asap7/ctb/base/6_final.def"
final_gds     = "build/4lane/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "d6fbf266d588bb90f251c85bb88ac23b804de1b6516c3ef029db47e36cc0ffd8"
places = "d4b2bd8473f8b38287902dd0c7a979652851b0b6523e2df4311ac4a2640cf307"
fill   = "f41ebab587bbf740633079eb23d7fb8a713bfe5aa665b9939fd4b26673d18dbc"

[count]
cells  = 79024
fill   = 87445

[gds]
"1/0"     = { layer = "", digest = "c8158dadd27c3e2ce00973cda175226ac9bf31575c7f0e653756f3b84403793f" }
"1/251"   = { layer = "", digest = "1b8117645fc26631f0018cedd76f33e68a87ed2395b7f15d65157dd35db32ce5" }
"2/0"     = { layer = "", digest = "9a3677500691c94bdf2a52de845c42c6aad0bcfe1244ae0be3035096d52f6ef5" }
"3/251"   = { layer = "", digest = "da61f28c982148a713534e2a70c80974bfdf5ce4002532ada66d167161bbf12e" }
"7/0"     = { layer = "GATE", digest = "1f0e05b47d8294ed15657875ef66ac9b3969b40112e383b7858333d80c356f44" }
"10/0"    = { layer = "", digest = "791dd4ab238286fe6046d03c80a2fc66b3fcc7dc8ffbe09c9bbb54a316f62e27" }
"11/0"    = { layer = "", digest = "fc918fef51e97faa58904812fd90e5c28283ae8fe338331250e1bfc2682d3a2c" }
"12/0"    = { layer = "", digest = "97059e29e73ce028d475006a85eb73c6733f77083b418bd33f0c09e4bdc56e7e" }
"13/0"    = { layer = "", digest = "4d3a0be96e76af3f8c77ab6f20bf6843d2b21ef4e21a9e9aea5d36d23c9e8383" }
"16/0"    = { layer = "", digest = "418e7562a10c9c82808ebe6c8acac20eadf5d058de1341a6f482f04fe3115c8d" }
"17/0"    = { layer = "", digest = "257cf9c7bd9c87e41683b0e64d4065f6b913d877f2326b4ffe86084678cc2416" }
"18/0"    = { layer = "V0", digest = "bce5c2176c884baf2008156deadf416d34a399f8badf780361845601af042986" }
"19/0"    = { layer = "M1", digest = "8e3b2e475cf5a0c87bb6765eed88a0f2449d0e987386e0c0fa0c17c5a006e517" }
"19/251"  = { layer = "M1.PIN", digest = "c0887eb70125d231843eb4d21385b181eec9320b9c13efc7f09a39c006a37dfc" }
"20/0"    = { layer = "M2", digest = "41a3605c71b945427819e49594625bcfd2a03aa86c03071dd4a33ed5f8ebae8c" }
"20/251"  = { layer = "M2.PIN", digest = "8996ed778b38a99effc4325bd967bda3b4a02d11847593c7b31355f4fd8e0848" }
"21/0"    = { layer = "V1", digest = "4b8d4473053dc583b6b475c00ec71654a83ca0bfd98988c43658141e212de719" }
"25/0"    = { layer = "V2", digest = "dfabc6424be51e701916d19f8d3c84416fb7915a23439d24a92e3f81013f6e7b" }
"30/0"    = { layer = "M3", digest = "ab7358a3dda9df5e2483c9f9890a49cc2c96ca502bf69b38a32dde195ce46f68" }
"35/0"    = { layer = "V3", digest = "f8a68fa588c0b9896b9843fbb9d05d3d4800e5fc48295c8737f4b65ac6bb9d74" }
"40/0"    = { layer = "M4", digest = "a58b0a49792f8eaf253fea3edb051c0ccc072d97208d55963e6a9e57c09197bb" }
"40/2"    = { layer = "M4.LABEL", digest = "dd875223716619dce16c98ae220518dba255004cc902b2bcd875bf9b61ed63af" }
"40/251"  = { layer = "M4.PIN", digest = "6059f34a7c238979f3aa4c9924cf510f9404be05078277f1ef46984e807dfad2" }
"45/0"    = { layer = "V4", digest = "299665d330282a10969b501a9e052eb082835536a902028f4269f591d4961f22" }
"50/0"    = { layer = "M5", digest = "5dfa9536e17f5c872862654dfa59d26f5f7c6328ff21f3779b136745706ccdbd" }
"50/2"    = { layer = "M5.LABEL", digest = "91248925b869e0869b0c4faa18619b2d201a9431f5085dfa30a5855be84ed389" }
"50/251"  = { layer = "M5.PIN", digest = "26f8cbc33039a7a229f8e06fb3bcb65ffd48a86aff9b5c075c910aea3b11a810" }
"55/0"    = { layer = "V5", digest = "f47efb8d41068b8287389d20351e1f0ba5effc4f8e00ee5912b1fe3b53ef4650" }
"60/0"    = { layer = "M6", digest = "0e99367383d5eead8435ed3a1857a4ab45095748c433c197ead087ee2a6eaafd" }
"65/0"    = { layer = "V6", digest = "803601ad02a61f6c218e29e49ad77273d6aecbbbe53cec3fb660307305c64124" }
"70/0"    = { layer = "M7", digest = "0b56faa9c940adbcfa2edba4ac5fd458b3adf636b8724ded3c3711728b1ac5b3" }
"75/0"    = { layer = "V7", digest = "8e6b35529b46034f07a5795d411ca8d4decfdec640b6579fa75cfe28c9222a6a" }
"80/0"    = { layer = "M8", digest = "29ce6a0ad278b8c6049a974795721676a104d04d912f5ce231437cae19e9cb1b" }
"85/0"    = { layer = "V8", digest = "95a068e611c33522489b5eaebe2f56037798cb132eabbf8da0e0548e23c9f4bc" }
"88/0"    = { layer = "", digest = "5f3cb7ba2425f7dc9c19d31197abd314ddca4c3af7c38f288ccb3155333cd1fc" }
"90/0"    = { layer = "M9", digest = "8badd92bea70e2614f9ed7532e7c0f71dff67fdf26abdeb95df3fd5dcc18ea1b" }
"90/2"    = { layer = "M9.LABEL", digest = "0452735a0ffaa6789515d25a11b25347b9206bd545697f14f1962f6276876c5b" }
"90/251"  = { layer = "M9.PIN", digest = "d9044d9d1a64b30f630197976675bb1e2394c64fbca6f8a2feebd541b2e97099" }
"97/0"    = { layer = "", digest = "1e8c2def5cf0180a3e76b180bc1dc79c9eb291f4b45f26dc3b7ef5b03b2a2cbd" }
"98/0"    = { layer = "", digest = "0114ef6da181caf08bf7f9e6342669208a79e3302b7cb5f8c31ab538452cf257" }
"100/0"   = { layer = "BOUNDARY", digest = "872226df112fdc81410edd875095ed872bd86f0f8f7111a8f3792bdac67ef4ee" }
"235/0"   = { layer = "DIEAREA", digest = "5fa86735e8b153768886f0e67470f0d51df524463b5a823bb540b096e23b282a" }
