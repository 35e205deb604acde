{
 "run": "release run of 1.4 on a clean clone of 7542ca7 with an empty build folder (run record Release 1.4 run)",
 "commit": "7542ca7c07d136a41e6b89534eb7dd4d3f61cba1",
 "klayout": "0.30.12",
 "gds": {
  "cluster": {
   "top": "lid_cluster",
   "dbu": 0.001,
   "layers": {
    "1/0": {
     "name": "Activ.drawing",
     "stack": "base",
     "shapes": 6014891,
     "digest": "561d08ef7f5e6bc8f454fa852e9f54acbbba037b91ec486f9c6b56388c841eca"
    },
    "1/22": {
     "name": "Activ.filler",
     "stack": "base",
     "shapes": 16193,
     "digest": "c810a087def0a16a9121bd1abcb9a7ab9a06114ae24db1b72ffdf2dc07459b8a"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 4786174,
     "digest": "c663ae2d815f42f099b43fbf4a20c8cd60db883bc8b801caee889583c1343159"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 14317530,
     "digest": "65560d3bc8128c288abd7ef9f016dd732894acc15643ec29a5c11b5dc57e4549"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 8986979,
     "digest": "3372ee669db2118ec43e225da85668c04208aac2221b0f4f17d3cf8392e12cfa"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 928587,
     "digest": "d6cd2654cc89466c32ae68a0caf8d4f3d08f2f90e0a1a3bef73adba64be75314"
    },
    "8/22": {
     "name": "Metal1.filler",
     "stack": "back end",
     "shapes": 21880,
     "digest": "85bf4de41345fef0dec78ef8d6d0bb89d3a5f178472eb8f3731ce6972e07c540"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 683109,
     "digest": "89b6387991d123d92e3b5843781d609944f185bc0382b5f8f064d53d86d2500e"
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
     "shapes": 4345497,
     "digest": "afdc6851e0e5a8aad5774e01f715b48de99f6ab9ef777ce1e65b0605c4e91ac1"
    },
    "10/2": {
     "name": "Metal2.pin",
     "stack": "back end",
     "shapes": 3615730,
     "digest": "690d77102c609f0840301491699b2c34b5e46cb971aa801726fc9e9177731463"
    },
    "10/22": {
     "name": "Metal2.filler",
     "stack": "back end",
     "shapes": 133657,
     "digest": "46bd9d6c576c8a0ae0981dc19dd5f4cbe35b582b871bf50d17341ce914bccecd"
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
     "shapes": 1259208,
     "digest": "4b28e9bc0972ac2dae33b4a87f972fb97ff3a2690f76cf7af35a1fb71fa161d9"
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
     "digest": "42dc35c25484d966d3c652529d55a03bcc687e5e563b4133bb7d25becf669d99"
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
     "digest": "ec982e2f0e7d2e02eecc3f38f3d82fb109b75c119272b9a661c255d8202337f4"
    },
    "30/0": {
     "name": "Metal3.drawing",
     "stack": "back end",
     "shapes": 1725713,
     "digest": "757c78e3d22ab8aa7c6727cbc68d1c8b1bc5e250607e473c3df0afd32d2c24f8"
    },
    "30/2": {
     "name": "Metal3.pin",
     "stack": "back end",
     "shapes": 1764472,
     "digest": "2086ffe35ff9e9c89a88de1c349caac62321bc37a1c64a1475c29d40314b33ee"
    },
    "30/22": {
     "name": "Metal3.filler",
     "stack": "back end",
     "shapes": 130976,
     "digest": "772c585a890de8ccc2e248f9178faabf17e1cce67d42c46e29e249e0294fc754"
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
     "shapes": 925576,
     "digest": "9a08ce866dd34b58e46edf544d8c5d474586a3640758d75fcc34ceaf69e9c420"
    },
    "49/0": {
     "name": "Via3.drawing",
     "stack": "back end",
     "shapes": 906219,
     "digest": "0b8230299823840dda52bffa0bbd152b2b94d7c4d16cd48ac43f9f0fcb53c827"
    },
    "50/0": {
     "name": "Metal4.drawing",
     "stack": "back end",
     "shapes": 242541,
     "digest": "4c8d459511f39bd059b252768a4ef753a81d5f604b64195b78dca3a0d0dafc98"
    },
    "50/2": {
     "name": "Metal4.pin",
     "stack": "back end",
     "shapes": 2080,
     "digest": "fb2988f56f29a3cb642f6e5b304fcaf4268bc5a827d70d1589d933b7bfef89ab"
    },
    "50/22": {
     "name": "Metal4.filler",
     "stack": "back end",
     "shapes": 120086,
     "digest": "a89f1349af93b18f38e975c62a1dd8a1e195fe7d0ca4e221a9931dec3d690916"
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
     "digest": "6f53c731ed56bec8fd1058187b52b73428c015885747a0d80cdc9bf53d4413df"
    },
    "66/0": {
     "name": "Via4.drawing",
     "stack": "back end",
     "shapes": 664192,
     "digest": "f70379ec3be526c61ac969640d9fd337db1c09b0dc2180d4b93c0127c17479f7"
    },
    "67/0": {
     "name": "Metal5.drawing",
     "stack": "back end",
     "shapes": 86431,
     "digest": "1eb62840096fa8bd79a62ec2dcf2535c6675a523bac790f2b257bed9390a830e"
    },
    "67/2": {
     "name": "Metal5.pin",
     "stack": "back end",
     "shapes": 112,
     "digest": "d06b8e9f859022b305fcfe2bfcff0e9904a8bca7aa72e32fc7eefca77ae57f17"
    },
    "67/22": {
     "name": "Metal5.filler",
     "stack": "back end",
     "shapes": 138421,
     "digest": "c0d216dec7a9b9993b0c076e02012bd73b52e557d353548fdca88a5922669532"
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
     "digest": "b9b353d8b259db5e718027889622b20b5686efe234ab55528cddd4079ed10e22"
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
    "126/22": {
     "name": "TopMetal1.filler",
     "stack": "back end",
     "shapes": 17569,
     "digest": "c2a32f2c736eb11e39398acaa14ec8d4678ca3ef140965a08504dc15bfd123cb"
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
    "134/22": {
     "name": "TopMetal2.filler",
     "stack": "back end",
     "shapes": 16217,
     "digest": "262c5809d12134a29985a0b341b2d6f910370aba44a26518bc6dd197c19dd9aa"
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
     "shapes": 251027,
     "digest": "23ff1a5d81748d4a9824d4ed5f3d5c726af5df817e7cb729483d560e22e958ce"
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
     "shapes": 1219335,
     "digest": "c149daaf21f5003c19e203d8176d479f4f72ed02fd91d0a70f62d428bfa3a99e"
    },
    "1/22": {
     "name": "Activ.filler",
     "stack": "base",
     "shapes": 1384,
     "digest": "4d35758c9b17d4dab170d5da78d0520739da265414ddcbf59c249bff16ec29dd"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 972208,
     "digest": "e51183e13345f5b598d2f3efc8863aaa1ce8576dd4b98bc54e152da6325fbc2c"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 2847650,
     "digest": "ec324c1cea2cd95bc559ccea7814cca2ebce2ea7c3f19eea5427ff2f32bfc2aa"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 1911806,
     "digest": "e919f45f2d367e1e0c344aa5ab3100b78191f9d276a887407696376df234dede"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 179476,
     "digest": "6206fae260db48fea8cb496eac7dc2ef3c2ed9649cba36900bfc01ca244f7e90"
    },
    "8/22": {
     "name": "Metal1.filler",
     "stack": "back end",
     "shapes": 2487,
     "digest": "b7962da4d8d808872ef950f7f207341e2d81294db69de7cb446e4ff390e4404c"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 134690,
     "digest": "d61edf15fdf0ec700c39b624a3823d5a773a10e521bfdd3b9141c9316f69dfea"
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
    "10/22": {
     "name": "Metal2.filler",
     "stack": "back end",
     "shapes": 23332,
     "digest": "2ae0d5308b9f9ae0e185245f28d033e6657eaf2704fbea22684e2466c0fb37fd"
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
     "shapes": 259412,
     "digest": "8f2ec2012ae6264a4f69d441d7f067fed82855562f02a7417879a05ee8c4afa2"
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
    "30/22": {
     "name": "Metal3.filler",
     "stack": "back end",
     "shapes": 22565,
     "digest": "05789ebd44ecd7b828c38136896db72e4392abef48bedf7a90f6de6f4fb1f149"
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
     "shapes": 195746,
     "digest": "51403b194467c81854b250898a74736436d6adc56b8a271c35f9666dd386572e"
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
    "50/22": {
     "name": "Metal4.filler",
     "stack": "back end",
     "shapes": 23204,
     "digest": "42a20791dc64399eb49174fe1308a30c069ef604183d89e77fa73fbcce3c6dd9"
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
    "67/22": {
     "name": "Metal5.filler",
     "stack": "back end",
     "shapes": 24147,
     "digest": "1bf4fab9570e686ced436a0e1a03eda15ba42e7abd96f88b41dd6cfd2c28dc84"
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
    "126/22": {
     "name": "TopMetal1.filler",
     "stack": "back end",
     "shapes": 3297,
     "digest": "786a6e3d57c3b909ddb7f68011e4b239b6b7da2c498c695349e1927346e8890b"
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
     "shapes": 47825,
     "digest": "c28b6f64a40acf47e4f58490f6b7faed22ae9569451fa2b2468390c6acd78ef2"
    }
   }
  }
 },
 "def": {
  "cluster": {
   "design": "lid_cluster",
   "units": 1000,
   "die": "( 0 0 ) ( 2517120 2105460 )",
   "components": 59703,
   "digest": "6c3e3406372aea3daa8f29770e3ffae88569650932d53f606dde6dfc63f8a29d",
   "tile_um": 250,
   "tiles": {
    "0_0": {
     "components": 1654,
     "digest": "90cc35436686081ae380db662f29b3f598cbe0cf1b03be2982eaf778ac1de32b"
    },
    "250_0": {
     "components": 4229,
     "digest": "ae8c298a848e4a74b72b2514e0bd0df32495cc076fd2ad1b496d666c09867bd5"
    },
    "500_0": {
     "components": 1004,
     "digest": "873e04d411a9b390e5fe509828733a8ab7963fb766e6c81eafd0f22d86085f97"
    },
    "1500_0": {
     "components": 650,
     "digest": "db19901dc974e0bc915e0e03a114ac762d43d0299e53620e5c83935f7d2f89bf"
    },
    "250_250": {
     "components": 5072,
     "digest": "eafb2f177fabc07479b37d543b946ade51d40ddd73cb334d05b7c65669ed56e0"
    },
    "500_250": {
     "components": 1135,
     "digest": "0b6c0bde2d6783e57d94f28efb2e066e2318d561caa19df4b860951cd9ba5d4b"
    },
    "1500_250": {
     "components": 726,
     "digest": "9994531692ed22add7a655f03e52871592ed7a63a701826c8140cd7ea41d663a"
    },
    "250_500": {
     "components": 4583,
     "digest": "4e519bdbcccbd8472274a3b0b2732adeec12243eedd2f7f32a5fe1be880f978f"
    },
    "500_500": {
     "components": 1016,
     "digest": "66e5c2fb7db8b40ff2b7ffcb65775a412c6a7db5af171ea82540995754ccd600"
    },
    "1500_500": {
     "components": 726,
     "digest": "9edeff636ce14df157307187a643da7445adc425cc4eae3fcb23069fd004e2a0"
    },
    "0_750": {
     "components": 1,
     "digest": "12a492f1bb74194c935bf3aa3abded101227a9189236ea9fa3e7ba7acbb7de25"
    },
    "250_750": {
     "components": 3476,
     "digest": "c62a29a537c9d108eafbb86fb42e815f3b7f11423502caa9a7ba213d9e40e0d0"
    },
    "500_750": {
     "components": 1038,
     "digest": "2ebc0534d145418cebd0ccbf7d61b02be1a8dd1aeb3cb2f046495e72af136312"
    },
    "1500_750": {
     "components": 737,
     "digest": "0c9deeb947a02ba56e5e63cb52118af62a6d9dfd124d5624b2779e3770d230bc"
    },
    "250_1000": {
     "components": 3355,
     "digest": "a113ee1a9f75889a21a762258402602e73e36069327ee7ce7ab11c0462d45603"
    },
    "500_1000": {
     "components": 1492,
     "digest": "52743535626459b11cf9dd2a6d02a9318cf97d52f8de79d64c52701eec4f8cb1"
    },
    "750_1000": {
     "components": 652,
     "digest": "f2725dbe9ef094bad0110b3da7d191df221d3cb5075db2ca42e72a9bb573aca6"
    },
    "1000_1000": {
     "components": 632,
     "digest": "f8d02b8823c2a90ab36404f2a3146b738da17c9f8a440b64d48bcefd11f048e2"
    },
    "1250_1000": {
     "components": 607,
     "digest": "b26c8ef68da1e99db589252625b5061b33fbe13a69dc3ca311924536a5b8d1e8"
    },
    "1500_1000": {
     "components": 1260,
     "digest": "c8c4bdbba4fd565ecb83cb407636cf4bafa29b3a8e0ca4b165a93b62ad187665"
    },
    "1750_1000": {
     "components": 596,
     "digest": "6224ecde534e6deee73175712aeb2cf70e35ca81e4e31e68dd356fdb467bd943"
    },
    "2000_1000": {
     "components": 596,
     "digest": "37f4cb0b81e70a620c21654ff8daf097a10af170c27a388dac8b5a96eeb37952"
    },
    "2250_1000": {
     "components": 589,
     "digest": "da3e68741183bb0c58d583840e538c3e917ac1c7fa26b1987505c0785db71577"
    },
    "0_1250": {
     "components": 1,
     "digest": "7967e13004e76c4fbe0c1a252aff8a6fb1fa7483fce856ea0ef65a74441b2de8"
    },
    "250_1250": {
     "components": 4539,
     "digest": "8ea32ebf22c3b4cca4fb1ba53c8b9cba3c532bb3b75a32d35e46a479173383db"
    },
    "500_1250": {
     "components": 1007,
     "digest": "be7fe85c46e155046314fa7d60dde182b31ac324c885b786dd158f522f9cf45d"
    },
    "1500_1250": {
     "components": 726,
     "digest": "87c706ae8a7aca2e82c6bc1401023f28dcb8c201ecb1bf1e240a6f20e7e744c9"
    },
    "250_1500": {
     "components": 4895,
     "digest": "3a1850f34ea493dcc4a396c43324d2244ef1c76e84067eb9b9602ed06e9e9dea"
    },
    "500_1500": {
     "components": 1096,
     "digest": "52e7cc2686b476402e6030be9ae56787ab6485809f723cd51e47fa7567f2ad7c"
    },
    "1500_1500": {
     "components": 727,
     "digest": "109f5a6fd1e263e6fbfa7bc601b8d5e76bed31f087c8375135d2e0ddc697dd5c"
    },
    "0_1750": {
     "components": 896,
     "digest": "57dca18acf46b1b7e55f93a94ebc434590ec97414da2a73da9929658924971d9"
    },
    "250_1750": {
     "components": 5095,
     "digest": "e112dfd297c706715be039449bbff71f6d4857b8e88ff42832952435846f75ed"
    },
    "500_1750": {
     "components": 1159,
     "digest": "381b4c2b4a99273ecc35a5307018416ac7dce9d5b5c0cc543fb3326d04e55667"
    },
    "1500_1750": {
     "components": 737,
     "digest": "7af1e57813b7cafd6756728be8e4310388e314080fd784c1fca0536903c1510f"
    },
    "0_2000": {
     "components": 1319,
     "digest": "8656d936865e90a0b7557f63ab3f6cd79d74a8e54be2567729c1a81c48d026c7"
    },
    "250_2000": {
     "components": 1186,
     "digest": "66752968466a61a997f91c4015d6f971c34c98f976cf73aa987f8a832dff9a5b"
    },
    "500_2000": {
     "components": 284,
     "digest": "b91b9f25addf3b390f86b0d1b1be6b534b64ce14c0871a61e61c36c9cd843a34"
    },
    "1500_2000": {
     "components": 210,
     "digest": "407f2ef691345449c6de5c0e2c1177fcced517e2a2c75c5415311b9fb8679008"
    }
   }
  }
 }
}
