# Image pipeline netlist drop sign-off of the tool's branches
include = "signoff/image_pipeline_drop.toml"
name = "image_pipeline_drop_tool-$branch"

# Give the branch with -D branch=tool-final. The baseline holds no lockup
# latch, so this entry fails on it rather than judging it by mistake.
[[allow]]
what = "latch"
names = ["*_lockup*"]
reason = "a lockup latch (DLLx1 or DHLx1, named CHAIN_lockupN after its chain and piece boundary) holds the shifted bit on every scan hop that crosses clock trees"
