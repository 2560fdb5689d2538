# ==============================================================================
# release_1.5_first.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "d2ef79d5869d6cc1d37fd2e547fbfc7e07b7193b"
configuration = "first revision at metal revision 1"
target        = "metal1-layouts"
make_args     = ""
flow          = "first"
chains        = "build/flow/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/flow/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/flow/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "af1212042a1bb522bd2d1eb3feb2cc2179f7ce827ba29e064c0ee1da7f1f6b53"
places  = "e3dc88a47edf71e93d15ec5da433b407e3713ad9e62ee80699c93507eccdeee0"
fill    = "44a2328a3135ed96446b2c682d891e298312d28104ae2f6e028a2ef27e8ad08e"
routing = "17dfcde0ee6f3f65a9e7105f535574f7c7ba1bf6a8022e7b63d98ecd51d668a6"

[count]
cells   = 61758
fill    = 69895
nets    = 55757

[gds]
"1/0"     = { layer = "", digest = "9104f3edb93946ab9f17c653f3b1e3451b6790a4c9872b054d9090b69d95f0ab" }
"1/251"   = { layer = "", digest = "2a1382ae0fe5e1cb75d259e9c4b4816b9fbf7aefbe22d6f0e2cf6a5cf04d07ff" }
"2/0"     = { layer = "", digest = "14f91f63cd12daec41f9f466c19f803699b7f54343f602d54266cca4d0a5b4cd" }
"3/251"   = { layer = "", digest = "7d72f0a93fe00390bd588f59874f75b463e8f02bff34ca1fef3910e8d88af740" }
"7/0"     = { layer = "GATE", digest = "52eb2e64eb4b2aa3f47c1974554a849357e3e3cf77d38541ccc1bf56f6247666" }
"10/0"    = { layer = "", digest = "9ecc0f48ffc4f5a620d42ddc515d7eefe90e8e70d33ccb5574e69b9102a5968e" }
"11/0"    = { layer = "", digest = "6dd679b75fde9e6ebca218161da238865cca32072c5cbda5442336c75b1c3ed9" }
"12/0"    = { layer = "", digest = "cb8227508860eab3410f338a2c4a80c620457592daad6cc3d172e22cc648b07d" }
"13/0"    = { layer = "", digest = "302f1dac467e8649e49a894403a190f81a8ba004b856d12bbea7859a34a22161" }
"16/0"    = { layer = "", digest = "e78b0ace7b8731431b6d6a5e8e425c23ca4658b93765ce0814dbbe5e92f00834" }
"17/0"    = { layer = "", digest = "6e4f07f909405abceb0e58e14d04f4439568c2d70e3eff81f6f84ec8462b0604" }
"18/0"    = { layer = "V0", digest = "bd0317e2db5fb464ee6d3f2473a97c68bb15ccd81b5255eb2c985defc47ebd04" }
"19/0"    = { layer = "M1", digest = "954903d16584d24555b1164444d74a18f35b75b6af6741ffbf2bc1ef0cf31481" }
"19/251"  = { layer = "M1.PIN", digest = "45784589249c3ee2678ee19a7387056d1f5d618ed5bdf57b8ce680c1ceb32c59" }
"20/0"    = { layer = "M2", digest = "bba95b60c10694cdee3ecd1ab6788dd50bd5e5c4829d0579dff98a2c6f5bde60" }
"20/251"  = { layer = "M2.PIN", digest = "a48786bf7b889afa00f2e5cf443d3ea670435ad9f878e6f9279beb89b54464f7" }
"21/0"    = { layer = "V1", digest = "f455966696d09df189556ce28247312996587cb5d665c8fbf898860c19cf0707" }
"25/0"    = { layer = "V2", digest = "b891e93bc100f45e3b0b15c68a5d62495a0769e86c87ed8ff7330af9d6519981" }
"30/0"    = { layer = "M3", digest = "a4e932c7ababac91402bf303632dd2cf7dba971789d7a3f8459a75086f64f99a" }
"35/0"    = { layer = "V3", digest = "117f5f7a23292099260491e0b8622fd353f18e96c3309a137b390f5e6cf50812" }
"40/0"    = { layer = "M4", digest = "50454454209ea769dc14f1506b79dcb3c1639f1785249ad54811c18df858fc00" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "1c22ad058414f99db53f01ecb3c74533212722cc53ab6be29ed1b03867198031" }
"50/0"    = { layer = "M5", digest = "3aabbeaeaaa13bf7cd65ecc4794330e2a0ed6af66c01135c4373553f19fb8c15" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "0f898152828a318d781d96d042f6c6028f1d1d149da91d4bc23c6cd70e83086b" }
"60/0"    = { layer = "M6", digest = "fd7d22355ca81f45803ac79fb45fda4d2f0137b85cc8cffaeac745c79549e9a5" }
"65/0"    = { layer = "V6", digest = "49ece1a60b68a42aca0e4782aea53bb479958d2bdc6a7b04b42aec7cc1a5fdc8" }
"70/0"    = { layer = "M7", digest = "f6c48f6ceddb99f4eb64a688abdf459ffd7c6e577426c952191e2d329f6e0572" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "d2e579a6f2c62c66287c2446d9c8cffdb0d8f2eb4723d74a901d9cdc77e2dda5" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "e0645e342149c3a55928b481db7ddd80cd07c0882e9176b8a654071208573575" }
"98/0"    = { layer = "", digest = "de2f56eee5466525c6be25a781fd4f02e6fe01c7b3aa59243744107bc7b596e0" }
"100/0"   = { layer = "BOUNDARY", digest = "bc7d976adc77c948081326179a12e4af7408a41a42804457401648a90d4aaf64" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
