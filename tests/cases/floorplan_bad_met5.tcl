# Signal wire above the block's routing layers

# Route one segment of irq on met5, which belongs to the top
set net [[ord::get_db_block] findNet irq]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db_block] getTech] findLayer met5] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 150000 100000
$encoder end
