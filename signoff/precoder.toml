include = "signoff/precoder_base.toml"

# every macro kind is busy in function, since both halves of each ping-pong are in use during a
# matrix; the requirements' figure for an active macro comes on top of the Liberty power
[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
