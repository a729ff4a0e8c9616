e4aff44d9a86f23f60ef680c0e0ec32b7281bfd45aa1f5859f00ef306e90f6f9  6_final.v
3a8e907a9624d9a5dffcbae2da1133e19d5f3b7456b276ee0286247c42f85123  6_final.def
