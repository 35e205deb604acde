{
 "run": "release 1.3 run: make signoff and make all on a clean clone of the release commit with an empty build folder",
 "commit": "353aba0695b65a3e2c63c899a179454cfe03adfa",
 "klayout": "0.30.12",
 "gds": {
  "cluster": {
   "top": "lid_cluster",
   "dbu": 0.001,
   "layers": {
    "1/0": {
     "name": "Activ.drawing",
     "stack": "base",
     "shapes": 5782099,
     "digest": "f85c7ef16e569d0a95f5048938c297d1001dbb60a600bb59bb82a4f1a096cd5d"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 4422289,
     "digest": "c271d30abfeacf18a2fdbaa96258b8c475c03e22226026f787990aed043bc4db"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 11538050,
     "digest": "163480348f1e031550c4ea25f9e7d6f0c474adff012c73a62bfff2b7f614b03a"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 8950395,
     "digest": "108cf57e65b58cf45e7db4ad6cfb08c7a18417c5ca4a9a778ab65bd847577603"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 892003,
     "digest": "dfa2cd07b4800203f277e4fde12b2db35cda6f52ec4b2a948d85d80a55192dcf"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 646525,
     "digest": "1ae8541cdb964e51aeb46ad3de3008eff24d744c463a2a42f8d6eb27958c1ac5"
    },
    "8/29": {
     "name": "Metal1.res",
     "stack": "back end",
     "shapes": 160,
     "digest": "ad1c7ee305183a6652d34fea487630365570e2bb2c5577a6a5556959e1cd8dd8"
    },
    "10/0": {
     "name": "Metal2.drawing",
     "stack": "back end",
     "shapes": 4345492,
     "digest": "092ec55eb8192f931b5ccf911d2f00ad55bdc9a9aef4455821881c3df6d92e2e"
    },
    "10/2": {
     "name": "Metal2.pin",
     "stack": "back end",
     "shapes": 3615730,
     "digest": "690d77102c609f0840301491699b2c34b5e46cb971aa801726fc9e9177731463"
    },
    "10/25": {
     "name": "Metal2.text",
     "stack": "back end",
     "shapes": 2299266,
     "digest": "b17dd13b16ce11d945c8abbd09720971ec2cc8b1d8c9e3ed5330bb1befbc98be"
    },
    "10/29": {
     "name": "Metal2.res",
     "stack": "back end",
     "shapes": 655552,
     "digest": "e59299c781aeb0389aacd4047581c24924b29b7d4c8cdc2160540442a1286063"
    },
    "14/0": {
     "name": "pSD.drawing",
     "stack": "base",
     "shapes": 1222624,
     "digest": "2f27a9f15ad566f52f73548cfd9b474ab931d39d52686bfdb32aa87ac3a3b8ad"
    },
    "16/0": {
     "name": "DigiBnd.drawing",
     "stack": "base",
     "shapes": 372040,
     "digest": "609e99f20a4fa3b557e27c5cd162247249914319d73b39cb621a8e1deac4ed4a"
    },
    "19/0": {
     "name": "Via1.drawing",
     "stack": "back end",
     "shapes": 3501829,
     "digest": "441fc5114ab8ca3525cdcf5c58da612270d104e28ef3db34dfb18b203894d498"
    },
    "25/0": {
     "name": "SRAM.drawing",
     "stack": "base",
     "shapes": 337536,
     "digest": "c0438a58576c1c451abee01c11c6af98ee1d17911e3f3015dfe8ecece41b75f3"
    },
    "29/0": {
     "name": "Via2.drawing",
     "stack": "back end",
     "shapes": 1729593,
     "digest": "d9eb840fd65520522d25c112a6c82d237cfacf12209b4838ed379b16964c1641"
    },
    "30/0": {
     "name": "Metal3.drawing",
     "stack": "back end",
     "shapes": 1725722,
     "digest": "ad9c1bac695253a85b4941457b1555096a84cd339f87b79e600d42b63f04fc63"
    },
    "30/2": {
     "name": "Metal3.pin",
     "stack": "back end",
     "shapes": 1764472,
     "digest": "2086ffe35ff9e9c89a88de1c349caac62321bc37a1c64a1475c29d40314b33ee"
    },
    "30/25": {
     "name": "Metal3.text",
     "stack": "back end",
     "shapes": 1059960,
     "digest": "1c9d441376b5c9a4830fd57aaea62f62c0eeb2637ac102e7e02cc514df5535a2"
    },
    "30/29": {
     "name": "Metal3.res",
     "stack": "back end",
     "shapes": 331520,
     "digest": "20a7e24afdff9780d533cbf75c50d98ae032440fa7608988dd9efffdb1fb1b59"
    },
    "31/0": {
     "name": "NWell.drawing",
     "stack": "base",
     "shapes": 907284,
     "digest": "570c35d8380df796e8c935887dffc493773d428273b3c1413841e5df364981db"
    },
    "49/0": {
     "name": "Via3.drawing",
     "stack": "back end",
     "shapes": 906224,
     "digest": "4812693b9a56da86645f323f1b869d2c361d6c83b06fcd9e097abdea6b2d1e14"
    },
    "50/0": {
     "name": "Metal4.drawing",
     "stack": "back end",
     "shapes": 242551,
     "digest": "4d4c2a0c516366dd0625795548677af1a911814139c09f2772950f3f7c8fe4a2"
    },
    "50/2": {
     "name": "Metal4.pin",
     "stack": "back end",
     "shapes": 2080,
     "digest": "fb2988f56f29a3cb642f6e5b304fcaf4268bc5a827d70d1589d933b7bfef89ab"
    },
    "50/25": {
     "name": "Metal4.text",
     "stack": "back end",
     "shapes": 2080,
     "digest": "6b6cab2c1c073043571086e16d16b49c5f09ccbb5ca83a08dd64af2ba86b27a8"
    },
    "63/0": {
     "name": "TEXT.drawing",
     "stack": "base",
     "shapes": 3777480,
     "digest": "17dc038ba144157fc6d5a29e0e85d0b5714380ef16d79f7857bf5a4a390285cf"
    },
    "66/0": {
     "name": "Via4.drawing",
     "stack": "back end",
     "shapes": 664192,
     "digest": "ccb30d855a99f77286df7e8d459cea5618a1f473b61ba71b42ab4396118b41c3"
    },
    "67/0": {
     "name": "Metal5.drawing",
     "stack": "back end",
     "shapes": 86431,
     "digest": "4df42ee9ce867738bd471512d27c281d421649185859b0d25c6f606e910a612f"
    },
    "67/2": {
     "name": "Metal5.pin",
     "stack": "back end",
     "shapes": 112,
     "digest": "d06b8e9f859022b305fcfe2bfcff0e9904a8bca7aa72e32fc7eefca77ae57f17"
    },
    "67/25": {
     "name": "Metal5.text",
     "stack": "back end",
     "shapes": 112,
     "digest": "7e0ab6358a427e7c186c9d5ab128628e449642401467568d6bf12f8866a9d6ec"
    },
    "99/31": {
     "name": "Recog.diode",
     "stack": "base",
     "shapes": 776,
     "digest": "5ef6423da5fc542f7517f8acdb6e84c9f67e23cb8e49c4f1ffea276ee15fb83e"
    },
    "125/0": {
     "name": "TopVia1.drawing",
     "stack": "back end",
     "shapes": 64036,
     "digest": "6e2357d9b489ced09d41d74ca9c887d10ba4fdbd91b04b4c19bee692d8ee33bf"
    },
    "126/0": {
     "name": "TopMetal1.drawing",
     "stack": "back end",
     "shapes": 18435,
     "digest": "986ac73b300e8453dd9329aceb418bb7b1ff5ab125208aa653cbcb9d2d56a553"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "stack": "back end",
     "shapes": 100,
     "digest": "ada3dd40c03be613d0c0782c08aa624cbdb1b47fd3789c4e6e385ae127b06fd5"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "stack": "back end",
     "shapes": 8,
     "digest": "b0f348ae1e3aac1bbd6a52899370a62d689e947436cf8fd37e2768411d620f22"
    },
    "133/0": {
     "name": "TopVia2.drawing",
     "stack": "back end",
     "shapes": 15598,
     "digest": "c903bca8dbd4d4d1b2b9c04f17ed338e1175571c1cdd88ccaca120c03f86dc3d"
    },
    "134/0": {
     "name": "TopMetal2.drawing",
     "stack": "back end",
     "shapes": 1517,
     "digest": "477f94a6fc501940b279b9476ecbcf94e739ce5912af2bf5433c2871629e5eba"
    },
    "134/2": {
     "name": "TopMetal2.pin",
     "stack": "back end",
     "shapes": 109,
     "digest": "02f55f657e8bb1284c182f67518c494b73d044c23302e90259992d36a62f71aa"
    },
    "134/25": {
     "name": "TopMetal2.text",
     "stack": "back end",
     "shapes": 11,
     "digest": "5f866ba1ed6fe1742a8baf40a0e842ee607f37b07de2a1efab113dfce697650f"
    },
    "189/4": {
     "name": "prBoundary.boundary",
     "stack": "base",
     "shapes": 232735,
     "digest": "ab599502714e5098e60381444218d5196b818b0dea5f7cad547991b12884a3c2"
    }
   }
  },
  "slice": {
   "top": "lid_slice",
   "dbu": 0.001,
   "layers": {
    "1/0": {
     "name": "Activ.drawing",
     "stack": "base",
     "shapes": 1176991,
     "digest": "d17e6c61f5ae904e55c5a1b1ccb014c93d1e8f55bfbbaa57a2b671677ea4627e"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 905843,
     "digest": "33baa8cc9f609a5d1f5ac37eb40c39b7006a690aceb7da818e03cc5705ee36a8"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 2340500,
     "digest": "008568042a43d4a5bc9ff98c7d4d4a7e86688e506695e83364fee85eb6833418"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 1905256,
     "digest": "083fc4e360fda5720383bcdb7983d59bbb920092f884c68d61003d44184949a1"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 172926,
     "digest": "dcd30556b3ed0e6a07f7e115bdaf0996246ac1b5442ae0abd76c19db9ec4cde4"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 128140,
     "digest": "a5db39247e724c4594bba8381bf53644db38c3777856513c328efc4342661e53"
    },
    "8/29": {
     "name": "Metal1.res",
     "stack": "back end",
     "shapes": 24,
     "digest": "e0f5d4ae938b06e8cd02ac09020629c490a117f8acea7e99dd2c8ae2cae414e8"
    },
    "10/0": {
     "name": "Metal2.drawing",
     "stack": "back end",
     "shapes": 883382,
     "digest": "c60f10ec3c10890eaca774ff647e392cfdb0023e74864e30ac5130984eed3996"
    },
    "10/2": {
     "name": "Metal2.pin",
     "stack": "back end",
     "shapes": 742312,
     "digest": "8efa562dcc27a31d9a031cd080b439c8376709b5ccc4455bb5b74d41790b1c6e"
    },
    "10/25": {
     "name": "Metal2.text",
     "stack": "back end",
     "shapes": 478056,
     "digest": "ee1e1e66fc66a918f0fc5315c2339131bfb1eda1cfa89ce5add7bbe960184fc8"
    },
    "10/29": {
     "name": "Metal2.res",
     "stack": "back end",
     "shapes": 131104,
     "digest": "cb3272e58d787e4d2877c45b6bb0e6e82485ce46d38fc453128280654c7fca66"
    },
    "14/0": {
     "name": "pSD.drawing",
     "stack": "base",
     "shapes": 252862,
     "digest": "33eaa78e02604656ad9fd89121a039e39beef468c701d9d806d833ecce622d6c"
    },
    "16/0": {
     "name": "DigiBnd.drawing",
     "stack": "base",
     "shapes": 80830,
     "digest": "748701ae1a92d7ae9b2eccc99f39aa5fe12c65ab2a6df338f6de1b267a438685"
    },
    "19/0": {
     "name": "Via1.drawing",
     "stack": "back end",
     "shapes": 719596,
     "digest": "fc75f7b59cae5648b3d4f8c4101298821a81492707b14a275e5bba2448c858dd"
    },
    "25/0": {
     "name": "SRAM.drawing",
     "stack": "base",
     "shapes": 74880,
     "digest": "6fa325e477f26f87ec03d48453d4972a56baf43806c110282685930644359db0"
    },
    "29/0": {
     "name": "Via2.drawing",
     "stack": "back end",
     "shapes": 346854,
     "digest": "d13fd22b630e772850f7a4358112d0e2addda12e8258ec31176860e04dd12ad8"
    },
    "30/0": {
     "name": "Metal3.drawing",
     "stack": "back end",
     "shapes": 358521,
     "digest": "0972807e2b89b6b5f09fdceac44da5f3160724d0b578453bc367aa5700c23fc2"
    },
    "30/2": {
     "name": "Metal3.pin",
     "stack": "back end",
     "shapes": 347560,
     "digest": "7cc7426a501a6dc22472166abe7da344a048f47282629d75c6f6885260b2db84"
    },
    "30/25": {
     "name": "Metal3.text",
     "stack": "back end",
     "shapes": 204584,
     "digest": "12eccd52c59f449e9f6424609f753c595d895a0bce44779c8f7b25cad509ca3e"
    },
    "30/29": {
     "name": "Metal3.res",
     "stack": "back end",
     "shapes": 66304,
     "digest": "b543c8aa2ab3efe4b0348fd55b0eef6932bf65f94634b9d70bf8158c5a9501b7"
    },
    "31/0": {
     "name": "NWell.drawing",
     "stack": "base",
     "shapes": 192471,
     "digest": "a7c943ee13318ca3473d9602b200a462b6c2ee23ee16d2329ae7aa074de14d10"
    },
    "49/0": {
     "name": "Via3.drawing",
     "stack": "back end",
     "shapes": 175906,
     "digest": "f6a352fcadc526955ff539f2c63f09dd8e3979a2a773ccd846161359a1e9614e"
    },
    "50/0": {
     "name": "Metal4.drawing",
     "stack": "back end",
     "shapes": 49343,
     "digest": "090af7e41f54ea3c359e02f136f68c81bfb6a87f8a0361a88ce437d29270e133"
    },
    "50/2": {
     "name": "Metal4.pin",
     "stack": "back end",
     "shapes": 400,
     "digest": "77e2c7f489cfd657872d2483394e98effb438e47e091e2ee36c0989bcd4f6969"
    },
    "50/25": {
     "name": "Metal4.text",
     "stack": "back end",
     "shapes": 400,
     "digest": "781fb2474b6d676d9672cedb8a7ec3ae26d6d7c21989711d54f41e0951a23192"
    },
    "63/0": {
     "name": "TEXT.drawing",
     "stack": "base",
     "shapes": 796352,
     "digest": "0bdf6eefdea18c50e5db1f8aefbf45105b96c158c6f62202861737f1dea7e6b7"
    },
    "66/0": {
     "name": "Via4.drawing",
     "stack": "back end",
     "shapes": 137784,
     "digest": "657a5679d79ef180c461a687950f4d2b17659fbd22d812b53766f83518360843"
    },
    "67/0": {
     "name": "Metal5.drawing",
     "stack": "back end",
     "shapes": 15488,
     "digest": "fdf8cbd724c20a8f11119442b470a961c7bae4488c7ca4b6198e4c29e667f2a4"
    },
    "67/2": {
     "name": "Metal5.pin",
     "stack": "back end",
     "shapes": 28,
     "digest": "22845b1d7a31619bbd10a2283ecb86f1dbd3e1eb7423680c709bf9cbc1796743"
    },
    "67/25": {
     "name": "Metal5.text",
     "stack": "back end",
     "shapes": 28,
     "digest": "fb1dcf17738e96d520e85891ce87f5b0dd20c1cd7a591d748840bfdd1cbb5f14"
    },
    "99/31": {
     "name": "Recog.diode",
     "stack": "base",
     "shapes": 80,
     "digest": "565e8a0e5a8cc42c34f9f02f61c858247a883b461ccfcbc30d193d8b582566f4"
    },
    "125/0": {
     "name": "TopVia1.drawing",
     "stack": "back end",
     "shapes": 7616,
     "digest": "0ba645586b5bbb3d8fdb91b2fe6c2af1e4de3f9851635e5d49ffe554d3ddfc34"
    },
    "126/0": {
     "name": "TopMetal1.drawing",
     "stack": "back end",
     "shapes": 2658,
     "digest": "73cb395928994101721d9c60cc66a1b8a0ac5bc069391f51954c1560daa5e108"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "stack": "back end",
     "shapes": 25,
     "digest": "8758b16bad25c4838d3c87115824901628a91d8c23cd2515c48c20190ba76f28"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "stack": "back end",
     "shapes": 2,
     "digest": "d594d71c26ff896b773c80019d709e79214ad5cc363a713f9a473cadc4b0c349"
    },
    "189/4": {
     "name": "prBoundary.boundary",
     "stack": "base",
     "shapes": 44550,
     "digest": "362e28c7dc2a5941ac36fbc096bcbb5998f31ffe393da1a509b51d00d2350eef"
    }
   }
  }
 },
 "def": {
  "cluster": {
   "design": "lid_cluster",
   "units": 1000,
   "die": "( 0 0 ) ( 2517120 2105460 )",
   "components": 54511,
   "digest": "ddd9b4c2a2a91c0256fd49b633253cbdb6e163856de2d8cd399dbdf4642fb20c",
   "tile_um": 250,
   "tiles": {
    "0_0": {
     "components": 1477,
     "digest": "699a753a476e21d21b47165db8dfc577e0e1a02787d3ecc17865a1d441253c22"
    },
    "250_0": {
     "components": 3814,
     "digest": "2cfed11933ec2b845f15254f834395e2825a3bed6f1457ed577415f02f21fa15"
    },
    "500_0": {
     "components": 914,
     "digest": "2a8ba6efba3523883543cebca55ca6c54dfac997f14850a36925d898a903e161"
    },
    "1500_0": {
     "components": 591,
     "digest": "94dc870c9717cc20f5a404d43f7974a2c9cc1bcd8575ae55f5d9440369fff99b"
    },
    "250_250": {
     "components": 4459,
     "digest": "b933586e077f9fa45e1ee50bb25f6a4c3a30a2062d85fced4b8eecdadac9e59d"
    },
    "500_250": {
     "components": 1015,
     "digest": "60186c29b17d03f2519c3bf8c94e3bdf5c1de8fd9732c9508dd9ece19988208f"
    },
    "1500_250": {
     "components": 660,
     "digest": "d93d86f89f95b6aaaa0383b8e899904dff507def0dca39b1095153e4410dfd7e"
    },
    "250_500": {
     "components": 4305,
     "digest": "73cf2d69d2232ec1532f62ad6572af7f428edb2b4bccec8f13060c0ec34dab91"
    },
    "500_500": {
     "components": 958,
     "digest": "a4738f00957d06b9fbcf3c88dcbd86f465090048a2c0dcc39776c231bcf4bb88"
    },
    "1500_500": {
     "components": 660,
     "digest": "4109b9e5d332ecec4b3e08c7df91c4690fe2885456876fa97f3e16a376ac62f5"
    },
    "0_750": {
     "components": 1,
     "digest": "12a492f1bb74194c935bf3aa3abded101227a9189236ea9fa3e7ba7acbb7de25"
    },
    "250_750": {
     "components": 3264,
     "digest": "05713294b35090279260ac0d4a05c3deef9f5c88cc263b7cdd9f909c8292b73c"
    },
    "500_750": {
     "components": 997,
     "digest": "31c47122ae1dc2453dfc742fe5f196dcb3238bcb74b6c0eb4bc130151653a9a6"
    },
    "1500_750": {
     "components": 674,
     "digest": "7caf5b7b2cd5fadaf7cbe750d26aaa5690a0d990611c62a64b937022e752d2bf"
    },
    "250_1000": {
     "components": 3197,
     "digest": "e46e7c63712551d535cc1aebe0b08c804364b587ac8718b2662dcf9bba0d7964"
    },
    "500_1000": {
     "components": 1382,
     "digest": "fa67020d3822bb3f6f709106b94ec1d9993a98339f5d870d0dc718ca402c4945"
    },
    "750_1000": {
     "components": 587,
     "digest": "e466816197389884c1ebdb62dd543e0d124b9b120a0c1d9f767933fd69ced88b"
    },
    "1000_1000": {
     "components": 566,
     "digest": "5a734b33f63d5d056291058f1e7fef412796d08885b75c9bfde5843de0892379"
    },
    "1250_1000": {
     "components": 536,
     "digest": "ce1ed54cb67b2a78cbf53a0819f140b8908b74f547732b4a86e497a586a9e9e7"
    },
    "1500_1000": {
     "components": 1130,
     "digest": "36ce31608b76a1232677850c1f40e61c60ad1cb7f51d541b1db4f5560f15bc3f"
    },
    "1750_1000": {
     "components": 521,
     "digest": "74c8b5c63a4dbfd7c09a635d0f12ac1ef85199fb292c38aae708918bee258988"
    },
    "2000_1000": {
     "components": 520,
     "digest": "5209c031e5a5b8442090ef2b76f4ff7298a64bdff139648fafdd456cccc1ef9a"
    },
    "2250_1000": {
     "components": 519,
     "digest": "091bb85fd123ef533203c39d72a96b270c5bd3ae5833f0ff4f9727f4c39120be"
    },
    "0_1250": {
     "components": 1,
     "digest": "7967e13004e76c4fbe0c1a252aff8a6fb1fa7483fce856ea0ef65a74441b2de8"
    },
    "250_1250": {
     "components": 4356,
     "digest": "8c98262b07f121fe91fd38148e15e3cf502411c57cc302d9813bfdab37df9fbd"
    },
    "500_1250": {
     "components": 960,
     "digest": "f678d29135635c84aa1ecc6b749a73540a910e4c9cac10656a8b91f28495320f"
    },
    "1500_1250": {
     "components": 660,
     "digest": "7970d241f1271e8cac46e9ba56794e3bbde0fa500860836dac85785c9448abe3"
    },
    "250_1500": {
     "components": 4412,
     "digest": "eb09cb5f51c38ca115ed6705e854ba19b910d007739ae6beb9db85d19fa2d2e0"
    },
    "500_1500": {
     "components": 988,
     "digest": "87bb5f315b186541041d23bd16c8fd38e4e33e9f53fe51be59882a0a55006b01"
    },
    "1500_1500": {
     "components": 661,
     "digest": "8526cded2ae31c36d308d3823c7a7044be7bb0f7b66cc25ff9011054e6190850"
    },
    "0_1750": {
     "components": 780,
     "digest": "4d5ea66e2761f64ba026f1a7aa982b65775f152f59dc8a4dab953fee4107e1eb"
    },
    "250_1750": {
     "components": 4517,
     "digest": "d7d24fa7d958801b54a32457ba8b2978ceb63f1dee9493f39ba752ef0c0386d5"
    },
    "500_1750": {
     "components": 1041,
     "digest": "b1aa0497d8759658fd4a5d0b860ca4a41c826c5e75963943d9e219b24afd3ffe"
    },
    "1500_1750": {
     "components": 670,
     "digest": "9ba0011cdb37044ee8a07e42ab39f8d114a278006c2c4c256379ee0389576e12"
    },
    "0_2000": {
     "components": 1157,
     "digest": "788d6037a8a01f01040d12e0846a6a849f23d72f7ed3d74a2f2ee40f16261745"
    },
    "250_2000": {
     "components": 1103,
     "digest": "65e04f5cdd488a49c22bc9499c4dd05a7807a7694452b7f371746933e5d905a0"
    },
    "500_2000": {
     "components": 267,
     "digest": "f03e844d03ff98870bba73bebe534f844f49adc29c782f41866aaefb3c97b91b"
    },
    "1500_2000": {
     "components": 191,
     "digest": "98db32aed7bd2ce49da064ca422796642cc41d2888542f7c7726f4dd8af9b90c"
    }
   }
  }
 }
}
