# Written by scripts/fingerprint.py (make fingerprint) from the routed layout, with the tool
# versions beside it; make check-fingerprint compares a rebuild with both.
odb sha256 = d80ea2743e9dcd7f1a3fcd172e9b235bfd7a2a4f31279bb1a03686c3eb5beb74
def sha256 = 910226b3151efd1758dbe140952a072ddb580282ed01b8f2dc2265d4c3c90f6e
gds unit = 0.001 um
gds top = dre
gds cells = 254 320a87effaf671d18d27e20f1cc443749a3c0c267aab489df67e74d0cce14509
gds layer 1/0 = 527 abc393c4415d7991f46ab9b62cf3b93dce867aba42bae149d44e26c365d6bb2c
gds layer 5/0 = 462 aaa8b83f2e0808bfb918f96e994a6fcf94d6c1a6b7237fe423c7d5ef7efd8af4
gds layer 6/0 = 4202 053230abed83630aa8deb683023a3ab6a90e3137626c1d608d040ddddbc9f95a
gds layer 8/0 = 2046 9030613d2a1e07660729193ff94f15d26953188c5525b0c23ef5ed3533bc3590
gds layer 8/2 = 668 d28a3caba0fbc803e8b6a9bfc56ad40d90cf6a86f7939964bb63ce8111d10bb8
gds layer 8/25 = 347 3fe924b5042da492873878b502803afcea3d61eb4ce7ed55f231912518e6f071
gds layer 8/29 = 1 0e8be25211a4dacec8f325211968e88ec82b05f56c86cd39914a204946b643eb
gds layer 10/0 = 672425 83df9724446a1097dd23dd62d7fdb3c797ef03467e5da8d3df0b8681e395f97b
gds layer 10/2 = 1096 df97da44dfa77ca6e79a5bbccb620e931f54d4e92a5fc744dad7669d78d5662e
gds layer 10/25 = 1080 4497d29ac5c6886babd8ae59810b2c88cb0338206551b93ffbd733a2e4279c62
gds layer 10/29 = 2 050fe76a4ca6263bd23499b22904bec4a0451cb769e5c2749213b7d1470746c1
gds layer 14/0 = 227 94c21374542c2f739174993e3349f76965b041347defe60f69c22632b793180f
gds layer 16/0 = 48 93ff307d98882f530671a2960b2ab7ba93fab09e42c98c07460c5ab41a2e1fcb
gds layer 19/0 = 124 9173ffd13f6a268a576b3f7f008c5ff7f36919a6bd1e4ff8f3aac4f0f41ca536
gds layer 25/0 = 4 e14df2c6548908624a53778ab92c3a80e242fb3f6e115ae9ecd65369c56869ef
gds layer 29/0 = 113 65a391d3e50aed57a5b9184c24e692a88f1019672247ddbaee3847d74cb2846f
gds layer 30/0 = 341523 a1f2be20700f31108d0aa8a661773fd5c31cfbbc721d2530df397a4b8a6fee40
gds layer 30/2 = 505 cf81a42dc9228a135510a9ce256544f3874621c52fdb91b4f5b1981e5c0e96ba
gds layer 30/25 = 501 8c47d75fc527c1851d36603f3d0a8f13c1fc3e58634c88095cfecf61424cafed
gds layer 30/29 = 2 bd616c071e5e1bd715952b542f8b811162104e88bc24a0f3cea54c5b70ce1e28
gds layer 31/0 = 115 311a3d33302fde1e15ee4fefd12f7d903e987760fd195badde160db7f7c9d217
gds layer 49/0 = 206 02770b831fc310c34f18f5a5e7704f8d4bc7cb4f6569d672a23c882c1a9ebab8
gds layer 50/0 = 76216 21f96da8d871e52c1004d43f06c02c53ac858891fa510de1882d83f60c81a322
gds layer 50/2 = 112 d729030e6610cabacf907c49c03320d0d12f09b66384bff9af7c44f2aa29dbe6
gds layer 50/25 = 112 faf1e5fb3a907f9cbadc00b5eeb09894f7a735535242aa87cc023e2243a51b56
gds layer 63/0 = 15 3d73446280e64496b409187a17661a9f68e3abfa4e9635f8787ae6ae3b14f01f
gds layer 66/0 = 97 f09a89f441b03bfab99e0df080e683359b4680bfbc4b6435e74142f4ac34e2ec
gds layer 67/0 = 43164 f4a464d21ecf10c05592cfa422c886a9c126069f1b91172b6fe200a521263186
gds layer 99/31 = 2 08d80bc9e569895067e5405e0a7088c5ce781981a89d06f59671f83dbfa14d19
gds layer 125/0 = 5 f7101a50d66bbb1b301ce12986ce5e76f03279cc7c14b46fbc43e235f55ff5e3
gds layer 126/0 = 948 f427d46c7322c20359f194a9c75774e6ba79bdc7eea47232a90a62df61a5fe26
gds layer 126/2 = 73 e98f95f8997a0e97caf82bf8648fe8d1c5e0e098d4f968ebdecaa093d5f21892
gds layer 126/25 = 2 d00f2ac7a0648dbb5959a7cb21f63eba5a1308be113e9e5c6735b6b1b0a01109
gds layer 189/4 = 62 fddedd1de851b88ac96f6f1b6d2a625c225f5987e0d44358793f11ff7687de2c
gds placement = 1353115 31c53afcd35e9d2f3780743ffa01f1f8541c4879748f9f9fa28669200296db86
