# Sourced by CI: the design tools that the build and checks call must be installed.
for tool in gatesyn laypnr eqcheck poppy; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        return 1
    fi
done
