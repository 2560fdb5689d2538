# ==============================================================================
# base3_metal1_4lane.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "18045339a58d8f4722b3cabcdb22ddf24228845c"
configuration = "four-lane derivative at metal revision 1"
target        = "metal1-layouts"
make_args     = "GRADE=4lane"
flow          = "4lane"
chains        = "build/4lane/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/4lane/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/4lane/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "1d4545a5f0dc3cfdf7a1b3633bd27393fa063c9a21f5c2be165f5cf238fe14c0"
places  = "92c244eb39a5d4ea8751cc28b7a0ec91c2d014c0cdbb085df10c89ded9860e37"
fill    = "0110e671547e5560fb4579e7ea1c642a12bb5e217b043356bdac31e15d139598"
routing = "359014335281d08c8e44056cbd07f1933fd35754e2f93229bfdf954d701cc486"

[count]
cells   = 80917
fill    = 87928
nets    = 73965

[gds]
"1/0"     = { layer = "", digest = "0fda581e9fe305be24421efd10615be55078e6b7f4fb538e405b37b3557a7282" }
"1/251"   = { layer = "", digest = "c9bf09694f1828dfb6752f4d4f9366b1577e0f858ba9ff8d240833c8d0279566" }
"2/0"     = { layer = "", digest = "69a63959c00d923f7dadde1e0bc2b2fca9da3bdf2ee687c94a7106109e607e2f" }
"3/251"   = { layer = "", digest = "3609777dff8011032f60758d73ea399384bb7e41566f118afa8eaa0b387fac10" }
"7/0"     = { layer = "GATE", digest = "e248cfef2249d254848aec28ad23e487007fe090b79843154d627e6a9555ebef" }
"10/0"    = { layer = "", digest = "7a5614fce74afe92aab00925645bc8a6031b5b5238fe663a9abc76bb474e8298" }
"11/0"    = { layer = "", digest = "8f20d305044d9a40a657b16dd18d510061792b529155be070e6af0d6be774612" }
"12/0"    = { layer = "", digest = "c96775776cd89e2a28b98d6f90fe34956b3bae594d5dfed5db98c55af5de0887" }
"13/0"    = { layer = "", digest = "a6e93d16a9a670413425426f5bb19b5a258deca3d5abdb6c089d4a43793418ab" }
"16/0"    = { layer = "", digest = "16d1b0fb3e7343ddaae95b7c4258ed471fc9683dc0cc0824ace050670def1dac" }
"17/0"    = { layer = "", digest = "6d54235865fda611f0e98cc0de4f4867d4b3bc6c38b457d0fc9c91da279f836a" }
"18/0"    = { layer = "V0", digest = "e86a79d0824a0c04a35f737e5128d4bcaf079541a172e3d89b3a419f775f6e3b" }
"19/0"    = { layer = "M1", digest = "9dc54389916903013a7a48f7ff6bc769795c0013e01e605c2c5efae7649ec3cc" }
"19/251"  = { layer = "M1.PIN", digest = "ecb01a9fb9e0d1546b23743c74cbb46d22ba0abe21c8e1dc7d68d6fcb6ea2be4" }
"20/0"    = { layer = "M2", digest = "fe5f72c368db9978c72044ca525d460ec86bb5543ae6e1d9a8eabea1f08aebf8" }
"20/251"  = { layer = "M2.PIN", digest = "e55e89981b01593c581f23f8fa61ba74b197c0aa1142ddfe6ce80625e405fd95" }
"21/0"    = { layer = "V1", digest = "63473b75c6b82a614fa16bd95438b5b8a6c0543f5bfcce5f2727df6a4019074e" }
"25/0"    = { layer = "V2", digest = "7fedcd8c9467ae5b1ce99253092f738b1dc92031b244277f90ed11913b2037c1" }
"30/0"    = { layer = "M3", digest = "4dfb8e46d4885bfeff40953bdd2b03764d7c83c2676dda7010b88b34a49bdfd4" }
"35/0"    = { layer = "V3", digest = "357d2d071a00bc6c6f878a5d8bae3587d9d26855a3848a071b1000973dac52f8" }
"40/0"    = { layer = "M4", digest = "41971b730a1f7ed5b93384386bc04f5d8e6099f9f01b7dfc81f35d2f6c39b85a" }
"40/2"    = { layer = "M4.LABEL", digest = "dd875223716619dce16c98ae220518dba255004cc902b2bcd875bf9b61ed63af" }
"40/251"  = { layer = "M4.PIN", digest = "6059f34a7c238979f3aa4c9924cf510f9404be05078277f1ef46984e807dfad2" }
"45/0"    = { layer = "V4", digest = "1394670bf895ec7ede08b71974966a40788c8e1490b638ec117e898ad5c1885f" }
"50/0"    = { layer = "M5", digest = "ee33d2f8375a76c01afee899c1ef82555a8e7706bed4dff2b785019681db91f0" }
"50/2"    = { layer = "M5.LABEL", digest = "91248925b869e0869b0c4faa18619b2d201a9431f5085dfa30a5855be84ed389" }
"50/251"  = { layer = "M5.PIN", digest = "26f8cbc33039a7a229f8e06fb3bcb65ffd48a86aff9b5c075c910aea3b11a810" }
"55/0"    = { layer = "V5", digest = "5f8a3c8a824fb56e52d0a595f3c510c26b1438a81d0a8cb24678b44032550683" }
"60/0"    = { layer = "M6", digest = "bc21f97259302651abb70a02f6bf876e6fb7b07f2381d7a05d79bb55afa57fd7" }
"65/0"    = { layer = "V6", digest = "2295bbefb453c081b346ca6bd90fbd6b12a8cd24c08ed7d3ef4e671f2d68e437" }
"70/0"    = { layer = "M7", digest = "0b9e7ed275f194014071c741df22cedb3eccfbd686b14d1edacabcf0f5771910" }
"75/0"    = { layer = "V7", digest = "8e6b35529b46034f07a5795d411ca8d4decfdec640b6579fa75cfe28c9222a6a" }
"80/0"    = { layer = "M8", digest = "29ce6a0ad278b8c6049a974795721676a104d04d912f5ce231437cae19e9cb1b" }
"85/0"    = { layer = "V8", digest = "95a068e611c33522489b5eaebe2f56037798cb132eabbf8da0e0548e23c9f4bc" }
"88/0"    = { layer = "", digest = "684d022cf8e43869313370deac062f0e3e7ea813769df977db56a097ec77ee18" }
"90/0"    = { layer = "M9", digest = "8badd92bea70e2614f9ed7532e7c0f71dff67fdf26abdeb95df3fd5dcc18ea1b" }
"90/2"    = { layer = "M9.LABEL", digest = "0452735a0ffaa6789515d25a11b25347b9206bd545697f14f1962f6276876c5b" }
"90/251"  = { layer = "M9.PIN", digest = "d9044d9d1a64b30f630197976675bb1e2394c64fbca6f8a2feebd541b2e97099" }
"97/0"    = { layer = "", digest = "7bfadeba1bc6056e82e31e4799a2a7c624236548d92cfadb736b6c31b0bb0a71" }
"98/0"    = { layer = "", digest = "e8605e3cdaaec98c5cd00f9fb651051d5b6562697361f3a46186f13b16224df9" }
"100/0"   = { layer = "BOUNDARY", digest = "9feee542fae6ddba91102dd0f29ec3ef0380dfb8ffd6127178dcd1d201906a50" }
"235/0"   = { layer = "DIEAREA", digest = "5fa86735e8b153768886f0e67470f0d51df524463b5a823bb540b096e23b282a" }
